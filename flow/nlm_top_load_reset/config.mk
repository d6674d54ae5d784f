# Release 1.4: release 1.3's top with the load and reset fixes, made on the
# metal layers of its final database with the spare cells that release 1.3
# left unused
include flow/nlm_top/config.mk

# synthesis of the patched copy, for the change's equivalence checks
design_json = build/load_reset/design.json

# the metal-only stage
export NLM_ECO_START = build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/6_final.odb
export NLM_ECO_TABLE = flow/nlm_top_load_reset/patch.tsv
export NLM_ECO_EDITS =
export NLM_ECO_ROUTE_ARGS =
# a net that the router moved keeps its new wire within this distance of a
# wire routed anew, um
export NLM_ECO_RESTORE_MARGIN = 1.0

# Release 1.2's final-stage ECO (fillers out, scan_en line, repairs and
# diodes) must not run on the changed database.
export PRE_FINAL_REPORT_TCL =
