# ==============================================================================
# repair.mk : repair margins and routing layers by stage
# ==============================================================================
#
# Kept apart from config.mk, which synthesis reads, and from the make
# rules, so that a change here redoes only the stages that use it.

# Timing repair on the built tree. The setup margin stands for part of what
# the routed block lost against the tree stage in R03 (48 ps at SS); the
# hold margin keeps the fast corner met through routing. Each setup
# iteration takes about 5 s at this size.
export CTS_SETUP_MARGIN     = 20
export CTS_SETUP_ITERATIONS = 300
export CTS_HOLD_MARGIN      = 12

# Hold repair in shift mode, ahead of routing. The chain paths are the func
# round's SI paths on the same tree, so they take its margin. At 15 ps, with
# the registers behind the regional gates timed, the round found 2,250
# endpoints short and put in 2,186 buffers. The scan inputs get a wider
# margin in the routed block's shift ECO round.
export SHIFT_HOLD_MARGIN = 12

# Global route
# Clocks run on M5 to M7, above the SRAMs' obstructions (M1 to M4), so that
# the channel registers' leaves cross the columns rather than detour round
# them (R04: up to 323 ps routed against 291 at the tree stage); M5 is also
# the layer whose resistance the tree stage estimates with.
export MIN_CLOCK_LAYER    = M5
export ROUTE_ADJUSTMENTS  = M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export ROUTE_SETUP_MARGIN = 10
export ROUTE_HOLD_MARGIN  = 10
