# LAYOUT PICTURE FOR THE README
# Macros with their names, the keep-out, the pins by edge group and the cells coloured by unit,
# drawn from the final DEF. The halo is the plan's, because the DEF keeps only the keep-out's
# placement blockage, which includes it.
FINAL_DEF ?= $(BUILD)/final/$(TOP)_final.def
README_PICTURE := $(BUILD)/$(TOP)_layout.png
PYTHON_EXE ?= python3
KEEPOUT_HALO := $(shell sed -n 's/^set ::rpe_keepout_halo  *\([0-9.]*\).*/\1/p' flow/plan.tcl)

.PHONY: readme-picture clean-readme-picture
readme-picture: $(README_PICTURE)

$(README_PICTURE): $(FINAL_DEF) scripts/layout_picture.py flow/plan.tcl
	@test -n "$(KEEPOUT_HALO)" || { echo "no rpe_keepout_halo in flow/plan.tcl"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --halo $(KEEPOUT_HALO) --out $@
	@ls -l $@

clean: clean-readme-picture
clean-readme-picture:
	rm -f $(README_PICTURE)
