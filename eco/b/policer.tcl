# New cells start beside the promotion buffer, on its ungated clock leaf.
set eco_anchor u_promotion_buffer.*
# The nets that the ECO routes again stay on M2 to M5, as in revision a's
# settings for the top (run HE21's nets beside a long clock net).
set eco_signal_layers M2-M5
