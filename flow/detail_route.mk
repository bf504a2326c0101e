# Detailed route, fill cells and the final database

# A route that has not closed after 50 minutes stops with its violations left, to be read.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1 -droute_time_limit 3000

# The router cures antennas itself; the flow's loop would route the whole block again.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap cells break M1.b, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
