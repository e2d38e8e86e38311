# PAIR OUTLINE
# The block outline of mvr_engine_pair in um, derived in the pair's floorplan notes. The
# top reads the same file to size its core and place both copies.
set pair_width 312.120
set pair_height 112.590
set pair_core_margin 1.080        ;# core inside the die on every side
