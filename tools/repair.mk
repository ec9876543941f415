# ---------------------------------------------------------------------------
# repair.mk : hold repair options, read by flow/config.mk and tools.mk
# ---------------------------------------------------------------------------
# Options of laypnr's repair_timing that OpenROAD's does not have.

# The hold repair otherwise goes on past its margin and pads ends that meet
# it narrowly: in run 80 the route stage's repair met its margin with 1,054
# buffers and then added 2,832 more. The ECO stage repairs hold to its own
# margin on extracted wires, as sign-off times it.
export CTS_REPAIR_ARGS  = -hold_missed_only
export HOLD_REPAIR_ARGS = -hold_missed_only
