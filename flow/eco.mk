# HOLD ECO
# SRAM inputs whose hold slack lies under the margin in any mode, at either corner, get a delay cell
# where setup leaves room for it. The margin covers the 77 ps by which the kit's newer cell Liberty
# reads hold worse than the platform's copy at these inputs.
ECO_HOLD_MARGIN := 0.12
ECO_SETUP_ROOM := 1.0
ECO_HOLD_CELL := sg13g2_dlygate4sd1_1
ECO_MODES := func shift bist
ECO_CORNERS := slow fast

# Each round is timed on the extraction of the one before it, since a new cell's net can come out
# longer than its estimate. The stage fails when an input is still under the margin after the last
# round, unless it is listed below with the reason why no delay cell can bring it there.
ECO_ROUNDS := 3
ECO_HOLD_LISTED :=
