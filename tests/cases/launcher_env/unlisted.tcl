# A stage setting read from a variable that the launcher does not pass
set corner $::env(SIGNOFF_CORNER)
puts "corner $corner"
