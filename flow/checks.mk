# Own checks on the final databases of both levels, and RTL coverage; included by the Makefile.
# make -k own-checks runs them all and lists every miss.

CHECK_PART_DB ?= $(PART)/6_final.odb
CHECK_TOP_DB ?= $(TOP)/6_final.odb
CHECKS ?= build/checks
LAYOUT_CORNERS := slow typical

.PHONY: own-checks coverage check-chains check-scan-part check-scan-top check-scan-damaged check-bist-program \
        check-bist check-bist-fault check-xprop check-layout-part check-layout-top check-vt-part check-vt-top \
        check-merge-equiv check-counts-equiv check-ingress-equiv check-abstract-part

own-checks: check-scan-part check-scan-top check-bist check-bist-fault check-xprop check-layout-part \
            check-layout-top check-vt-part check-vt-top check-merge-equiv check-counts-equiv check-ingress-equiv \
            check-abstract-part

# The partition's merge unit and count arrays against the RTL before their change; the
# counts proof takes up to half an hour
check-merge-equiv:
	scripts/merge_equiv.sh $(CHECKS)/merge_equiv

check-counts-equiv:
	scripts/counts_equiv.sh $(CHECKS)/counts_equiv

# The top's ingress against its RTL before the hash became a prefix adder
check-ingress-equiv:
	scripts/ingress_equiv.sh $(CHECKS)/ingress_equiv

# Chain descriptions for the test program; the top's follows each chain through the partition's
check-chains: $(CHECK_PART_DB) $(CHECK_TOP_DB)
	openroad -python -no_init scripts/chain_description.py --db $(CHECK_PART_DB) --out $(CHECKS)/tns_part_chains.txt
	openroad -python -no_init scripts/chain_description.py --db $(CHECK_TOP_DB) \
	  --block-chains tns_part=$(CHECKS)/tns_part_chains.txt --out $(CHECKS)/tns_top_chains.txt

# Scan shift through every chain
check-scan-part: check-chains
	scripts/scan_shift_sim.sh $(CHECK_PART_DB) $(CHECKS)/tns_part_chains.txt $(CHECKS)/scan_part

check-scan-top: check-chains
	scripts/scan_shift_sim.sh $(CHECK_TOP_DB) $(CHECKS)/tns_top_chains.txt $(CHECKS)/scan_top \
	  $(CHECK_PART_DB) $(CHECKS)/tns_part_chains.txt

# Seen to fail: the partition's description with a wrong launch edge (chain 1), a flop left out
# (chain 2) and a wrong capture edge (chain 3); chain 0 must still pass
check-scan-damaged: check-chains
	awk -f tests/cases/chains_damaged.awk $(CHECKS)/tns_part_chains.txt $(CHECKS)/tns_part_chains.txt \
	  > $(CHECKS)/tns_part_chains_damaged.txt
	scripts/scan_shift_sim.sh $(CHECK_PART_DB) $(CHECKS)/tns_part_chains_damaged.txt $(CHECKS)/scan_damaged; \
	  test $$? -eq 1
	grep "^chain 0: .* 0 mismatches, 0 off edge" $(CHECKS)/scan_damaged/sim.log
	grep "^chain 1: .* 0 mismatches, [1-9][0-9]* off edge" $(CHECKS)/scan_damaged/sim.log
	grep "^chain 2: described 1781 flops parity 1, measured 1782 parity 0, [1-9]" $(CHECKS)/scan_damaged/sim.log
	grep "^chain 3: .* [1-9][0-9]* mismatches" $(CHECKS)/scan_damaged/sim.log

# BIST description and TAP vectors for the test program, read from the final netlists
CHECK_PART_NETLIST ?= $(CHECK_PART_DB:.odb=.v)
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DB:.odb=.v)
BIST_FAIL_EXAMPLE ?= u_part5/g_bank[2].u_bank.u_macro

check-bist-program: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	python3 scripts/bist_program.py --top-netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
	  --fail-example '$(BIST_FAIL_EXAMPLE)' --limit 20000 --out $(CHECKS)

# BIST from the TAP on both netlists with those vectors: every macro passes within 20,000 clk cycles
check-bist: check-bist-program
	scripts/bist_gate_sim.sh $(CHECK_TOP_DB) $(CHECK_PART_DB) $(CHECKS)/tns_top_bist.txt \
	  $(CHECKS)/tns_top_bist.vec $(CHECKS)/bist

# The same with one stuck bit in the example macro, which must read as the description says
check-bist-fault: check-bist-program
	scripts/bist_gate_sim.sh --model tests/cases/fakeram_256x64_stuck_one.v \
	  --model tests/cases/fakeram_256x128_stuck_one.v --stuck '$(BIST_FAIL_EXAMPLE)' \
	  $(CHECK_TOP_DB) $(CHECK_PART_DB) $(CHECKS)/tns_top_bist.txt $(CHECKS)/tns_top_bist_fail.vec \
	  $(CHECKS)/bist_fault

# No control output unknown after reset, four-state on the RTL
check-xprop:
	scripts/xprop_sim.sh $(CHECKS)/xprop

# The delivered abstract leaves the top one M6 track in three over the partition
check-abstract-part: $(CHECK_PART_DB) $(PART)/tns_part.lef
	mkdir -p $(CHECKS)
	openroad -python -no_init scripts/check_floorplan.py --db $(CHECK_PART_DB) \
	  --settings flow/tns_part/settings.tcl --abstract $(PART)/tns_part.lef --abstract-only \
	  --report $(CHECKS)/abstract_tns_part.txt

# Utilization, insertion delay and skew at each corner; the top reads the partition's figures
check-layout-part: $(CHECK_PART_DB)
	mkdir -p $(CHECKS)
	for corner in $(LAYOUT_CORNERS); do \
	  DB=$(CHECK_PART_DB) CORNER=$$corner OUT=$(CHECKS)/layout_tns_part_$$corner.txt \
	    openroad -threads 4 -no_init -exit scripts/layout_figures.tcl > $(CHECKS)/layout_tns_part_$$corner.log 2>&1; \
	  status=$$?; grep "^layout_figures" $(CHECKS)/layout_tns_part_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-layout-top: check-layout-part $(CHECK_TOP_DB)
	mkdir -p $(CHECKS)
	for corner in $(LAYOUT_CORNERS); do \
	  DB=$(CHECK_TOP_DB) CORNER=$$corner OUT=$(CHECKS)/layout_tns_top_$$corner.txt \
	    PART_LIB=$(PART)/tns_part_$$corner.lib PART_FIGURES=$(CHECKS)/layout_tns_part_$$corner.txt \
	    openroad -threads 4 -no_init -exit scripts/layout_figures.tcl > $(CHECKS)/layout_tns_top_$$corner.log 2>&1; \
	  status=$$?; grep "^layout_figures" $(CHECKS)/layout_tns_top_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# SLVT share of the cells, at most 35%
check-vt-part: $(CHECK_PART_DB)
	openroad -python -no_init scripts/vt_share.py --db $(CHECK_PART_DB) --limit 35

check-vt-top: $(CHECK_TOP_DB)
	openroad -python -no_init scripts/vt_share.py --db $(CHECK_TOP_DB) --limit 35

# Line and branch coverage of the RTL by the benches, 90% each, measured by the sign-off command
coverage:
	signoff run signoff/tns_part.toml -j 4 --only coverage --out build/coverage/tns_part
	signoff run signoff/tns_top.toml -j 4 --only coverage --out build/coverage/tns_top
