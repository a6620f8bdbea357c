# pin table of the integration notes, from the hand-off LEF
PIN_LEF ?= $(HANDOFF)/$(TOP).lef
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_ARGS ?=
PIN_TABLE_BAD := $(SCRIPTS_BUILD)/pin_table_fails
pin_table = python3 scripts/pin_table.py --lef $(1) --interface doc/interface.rst $(PIN_TABLE_ARGS)

.PHONY: pin-table pin-table-check pin-table-fails

pin-table:
	@test -f $(PIN_LEF) || { echo "pin-table: no $(PIN_LEF), run make handoff"; exit 1; }
	$(call pin_table,$(PIN_LEF)) --output $(PIN_TABLE)

pin-table-check:
	@test -f $(PIN_LEF) || { echo "pin-table-check: no $(PIN_LEF), run make handoff"; exit 1; }
	@$(call pin_table,$(PIN_LEF)) --check $(PIN_TABLE)

# hclk moved 40 um east along the south edge must fail the committed table
pin-table-fails:
	@test -f $(PIN_LEF) || { echo "pin-table-fails: no $(PIN_LEF), run make handoff"; exit 1; }
	@rm -rf $(PIN_TABLE_BAD) && mkdir -p $(PIN_TABLE_BAD)
	python3 tests/cases/lef_pin_moved.py $(PIN_LEF) $(PIN_TABLE_BAD)/moved.lef hclk 40
	@if $(call pin_table,$(PIN_TABLE_BAD)/moved.lef) --check $(PIN_TABLE) > $(PIN_TABLE_BAD)/check.log; then \
		echo "pin-table-fails: the table passed a LEF with hclk moved"; exit 1; fi
	@grep -q '^FAIL pin table: $(PIN_TABLE) differs' $(PIN_TABLE_BAD)/check.log
	@awk '/^ +\* - ``hclk``/ { left = 5 } left && left-- && /^[-+] +- x = / { found++ } END { exit found != 2 }' $(PIN_TABLE_BAD)/check.log
	@grep '^[-+] ' $(PIN_TABLE_BAD)/check.log
	@echo "pin-table-fails: the check failed on the moved pin, as it must"
