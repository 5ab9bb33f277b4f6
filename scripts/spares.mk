# Spare cells of each routed level: reach from the registers, area share and hand-off list

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build

SPARES_OUT ?= $(BUILD)/spares
SPARES_CELL_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARES_REACH ?= 150
SPARES_SHARE_MIN ?= 1.0
SPARES_SHARE_MAX ?= 2.0

.PHONY: spares-lane spares-rfc spares-cases

# $(1) level, $(2) routed DEF
define spares_recipe
	mkdir -p $(SPARES_OUT)
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) scripts/spare_cells.py --def $(2) --lef $(SPARES_CELL_LEF) --level $(1) \
	  --reach $(SPARES_REACH) --share-min $(SPARES_SHARE_MIN) --share-max $(SPARES_SHARE_MAX) \
	  --report $(SPARES_OUT)/$(1).txt --list $(SPARES_OUT)/$(1).csv
endef

spares-lane:
	$(call spares_recipe,lane,$(BUILD)/lane/final.def)

spares-rfc:
	$(call spares_recipe,rfc,$(BUILD)/rfc/final.def)

spares-cases:
	PDK_ROOT=$(PDK_ROOT) bash tests/cases/spares/run.sh
