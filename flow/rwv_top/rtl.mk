# RTL of the top level: the files of design.json that rwv_top reaches,
# rwv_group aside
TOP_DESIGN_JSON ?= $(TOP_ROOT)/design.json
TOP_RTL_FILES ?= $(shell python3 $(TOP_ROOT)/flow/rwv_top/top_files.py $(TOP_ROOT) $(TOP_DESIGN_JSON))
