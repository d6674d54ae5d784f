# release 1.3: the frozen top's settings, with the RTL of the patched copy
include flow/nlm_top/config.mk

design_json = build/long_flag/design.json
