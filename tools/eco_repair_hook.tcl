# Settings of laypnr's repair for the release 1.2 ECO, sourced by eco/repair.tcl
# The ECO adds under a hundred cells, so area counts for little against the
# 50 ps of setup slack that release 1.2 asks for, and the repair may spend it.
set_opt_config -area_per_period 20
