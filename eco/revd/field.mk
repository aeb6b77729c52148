# ----------------------------------------------------------------------------
# field.mk : spare field report and metal-only GDS comparison
# ----------------------------------------------------------------------------

SPARE_FIELD_LEVELS = gde_slice gde_cal gde_top
SPARE_FIELD_DIR    = $(OUT)/revd
GDS_XOR_DIR        = $(OUT)/revd1

# Base layers of a metal-only change (front end, middle of line, threshold
# marks, cell outlines and the die), and the masks that revision D1 leaves
# as revision D had them: M1, and V4 up to M9.
GDS_HELD ?= well,fin,GATE,GCut,Active,Nselect,Pselect,LIG,LISD,V0,SDT,SLVT,LVT,BOUNDARY,DIEAREA,M1,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9

GDS_XOR_D  = $(SPARE_FIELD_DIR)/gde_top/results/asap7/gde_top/base/6_final.gds
GDS_XOR_D1 = $(GDS_XOR_DIR)/gde_top/results/asap7/gde_top/base/6_final.gds

.PHONY: spare-field spare-field-bad gds-xor gds-xor-bad

# ============================================================================
# Spare field
# ============================================================================

# Revision C's DEFs, where they are built, give the utilization before the field.
spare-field:
	mkdir -p $(SPARE_FIELD_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py \
	  $(foreach level,$(SPARE_FIELD_LEVELS),$(SPARE_FIELD_DIR)/$(level)/$(level)_final.def) \
	  $(foreach def,$(wildcard $(foreach level,$(SPARE_FIELD_LEVELS),$(OUT)/revc/$(level)/$(level)_final.def)),--before $(def)) \
	  > $(SPARE_FIELD_DIR)/spare_field.txt; status=$$?; cat $(SPARE_FIELD_DIR)/spare_field.txt; exit $$status

# The committed case must match its generator. The field with all three
# groups passes, and the same field less its third group must fail on reach
# alone.
spare-field-bad:
	mkdir -p $(SPARE_FIELD_DIR)/cases
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/tests/cases/gen_spare_field_gap.py $(SPARE_FIELD_DIR)/cases/spare_field_gap.def
	cmp $(SPARE_FIELD_DIR)/cases/spare_field_gap.def $(ROOT)/tests/cases/spare_field_gap.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/tests/cases/gen_spare_field_gap.py --complete $(SPARE_FIELD_DIR)/cases/spare_field_full.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py $(SPARE_FIELD_DIR)/cases/spare_field_full.def
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/spare_field.py $(ROOT)/tests/cases/spare_field_gap.def \
	  > $(SPARE_FIELD_DIR)/cases/spare_field_gap.txt; test $$? -eq 1
	cat $(SPARE_FIELD_DIR)/cases/spare_field_gap.txt
	grep -q "FAULT 1 of 7 control registers have no group within 25.0 um" $(SPARE_FIELD_DIR)/cases/spare_field_gap.txt
	test $$(grep -c FAULT $(SPARE_FIELD_DIR)/cases/spare_field_gap.txt) -eq 1

# ============================================================================
# GDS comparison
# ============================================================================

gds-xor:
	mkdir -p $(GDS_XOR_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/gds_xor.py $(GDS_XOR_D) $(GDS_XOR_D1) --held $(GDS_HELD) \
	  > $(GDS_XOR_DIR)/gds_xor.txt; status=$$?; cat $(GDS_XOR_DIR)/gds_xor.txt; exit $$status

# Two small layouts that differ on M1 inside a cell placed four times and on
# M2 in the top. Holding GATE passes, holding M1 fails, and a missing file
# cannot run.
define GDS_XOR_CASE
import sys
import klayout.db as db

for name, grow in (("first", 0.0), ("second", 0.054)):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gds_xor_case")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(7, 0)).insert(db.DBox(0.0, 0.0, 0.02, 0.27))
    leaf.shapes(layout.layer(19, 0)).insert(db.DBox(0.0, 0.0, 0.072 + grow, 0.018))
    for column in range(4):
        top.insert(db.DCellInstArray(leaf.cell_index(), db.DTrans(column * 0.216, 0.0)))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(0.0, 0.5, 1.0, 0.518 + grow))
    layout.write(f"{sys.argv[1]}/{name}.gds")
endef

gds-xor-bad: export GDS_XOR_CASE_SCRIPT = $(GDS_XOR_CASE)
gds-xor-bad:
	rm -rf $(GDS_XOR_DIR)/case && mkdir -p $(GDS_XOR_DIR)/case
	printf '%s\n' "$$GDS_XOR_CASE_SCRIPT" > $(GDS_XOR_DIR)/case/make_case.py
	$(PYTHON) $(GDS_XOR_DIR)/case/make_case.py $(GDS_XOR_DIR)/case
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/gds_xor.py $(GDS_XOR_DIR)/case/first.gds $(GDS_XOR_DIR)/case/second.gds \
	  --held GATE
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/gds_xor.py $(GDS_XOR_DIR)/case/first.gds $(GDS_XOR_DIR)/case/second.gds \
	  --held GATE,M1 > $(GDS_XOR_DIR)/case/held.txt; test $$? -eq 1
	cat $(GDS_XOR_DIR)/case/held.txt
	grep -q "FAULT held layers differ: M1$$" $(GDS_XOR_DIR)/case/held.txt
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) $(ROOT)/scripts/gds_xor.py $(GDS_XOR_DIR)/case/missing.gds $(GDS_XOR_DIR)/case/second.gds; \
	  test $$? -eq 2
