# The global route of the nets that the ECO routes again is set to M2 to
# M5. The top's nine long clock nets run on M6 and M7 with no
# non-default rule, and two of run HE21's ECO nets took the M6 track
# beside a trunk net (3.5 fF more on it, about 4 ps later below it). In
# HE25 28 of the 150 new nets still had wires on M6 or M7, 26 of them on
# guides that the global route put on M6, which the stage now routes again
# within the range (runs EL1 and EL5).
set eco_signal_layers M2-M5
