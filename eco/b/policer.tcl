# New cells start beside the promotion buffer, on its ungated clock leaf.
set eco_anchor u_promotion_buffer.*
# The global route of the nets that the ECO routes again is set to M2 to
# M5, as in revision a's settings for the top. In HE31 40 of the 122 new
# nets still had wires on M6 or M7, 23 of them on guides that the global
# route put on M6, and 17 on the detailed router's detours (run EL1).
set eco_signal_layers M2-M5
# The patch joins the promotion buffer to the registers 90 to 170 um east
# of it, and the routed slews come out about a fifth above the estimate
# (run HE28: eco_b_4/C 442 ps at SS against 364 estimated, eco_b_2/A
# 339 ps, not flagged at 90%), so the new nets are held to 75% and a new
# driver with no stronger cell takes a buffer.
set eco_slew_share 0.75
set eco_slew_buffer BUFx4_ASAP7_75t_R
