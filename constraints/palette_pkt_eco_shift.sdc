# The ECO revision is timed to the aging review's figures for production, 0.06 ns of hold
# uncertainty and a 0.8 ns transition limit, and to nothing else that differs from the base.
# It reads the base revision's file, so the two can't drift apart.
set hold_uncertainty 0.06
set max_transition 0.8
source constraints/palette_pkt_shift.sdc
