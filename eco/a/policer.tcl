# The nets that the ECO routes again stay on M2 to M5. The top's nine
# long clock nets run on M6 and M7 with no non-default rule, and two of
# run HE21's ECO nets took the M6 track beside a trunk net: 3.5 fF more
# on it and about 4 ps later at the registers below it.
set eco_signal_layers M2-M5
