# Generated tables of the integration notes; included by the Makefile, whose PART, TOP and PLATFORM_DIR it uses

DOCS_TABLES := doc/generated
DOCS_CASES := build/docs_cases
DOCS_PART_DB ?= $(PART)/6_final.odb
DOCS_TOP_DB ?= $(TOP)/6_final.odb

# The top's views come from its database's folder when they are there, else from the top of record
DOCS_TOP_VIEWS ?= $(if $(wildcard $(dir $(DOCS_TOP_DB))tns_top_slow.lib),$(dir $(DOCS_TOP_DB)),build/tns_top/)
DOCS_VIEWS := $(foreach corner,slow typical fast,$(DOCS_TOP_VIEWS)tns_top_$(corner).lib) \
  $(foreach corner,slow typical fast,$(PART)/tns_part_$(corner).lib)

.PHONY: docs-tables collision-counts check-docs-cases

# Read straight from the final databases and views, so that no layout stage is remade for a table
docs-tables:
	mkdir -p $(DOCS_TABLES)
	openroad -threads 1 -python -no_init scripts/pin_table.py --db $(DOCS_TOP_DB) --out $(DOCS_TABLES)/tns_top_pins.rst
	openroad -threads 1 -python -no_init scripts/pin_table.py --db $(DOCS_PART_DB) --out $(DOCS_TABLES)/tns_part_pins.rst
	python3 scripts/clock_insertion.py $(DOCS_VIEWS) --out $(DOCS_TABLES)/clock_insertion.rst

# Every bench run on the RTL with the collision monitor bound in, about five minutes on one thread
collision-counts:
	mkdir -p $(DOCS_TABLES)
	python3 scripts/collision_counts.py --work build/collisions --out $(DOCS_TABLES)/collision_counts.rst

# Both scripts must refuse these inputs: exit 2 for a file that is no database or view, 1 for a die without pins
check-docs-cases:
	rm -rf $(DOCS_CASES)
	mkdir -p $(DOCS_CASES)
	printf 'read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef\nread_def tests/cases/pin_table_no_pins.def\nwrite_db $(DOCS_CASES)/no_pins.odb\n' \
	  | openroad -no_init -threads 1 > $(DOCS_CASES)/no_pins_db.log 2>&1
	openroad -threads 1 -python -no_init scripts/pin_table.py --db tests/cases/pin_table_not_a_database.txt \
	  --out $(DOCS_CASES)/not_a_database.rst > $(DOCS_CASES)/not_a_database.log 2>&1; test $$? -eq 2
	openroad -threads 1 -python -no_init scripts/pin_table.py --db $(DOCS_CASES)/no_pins.odb \
	  --out $(DOCS_CASES)/no_pins.rst > $(DOCS_CASES)/no_pins.log 2>&1; test $$? -eq 1
	python3 scripts/clock_insertion.py tests/cases/pin_table_not_a_database.txt \
	  --out $(DOCS_CASES)/not_a_view.rst > $(DOCS_CASES)/not_a_view.log 2>&1; test $$? -eq 2
	grep -h "cannot run\|FAIL" $(DOCS_CASES)/not_a_database.log $(DOCS_CASES)/no_pins.log $(DOCS_CASES)/not_a_view.log
	test ! -e $(DOCS_CASES)/not_a_database.rst -a ! -e $(DOCS_CASES)/no_pins.rst -a ! -e $(DOCS_CASES)/not_a_view.rst
