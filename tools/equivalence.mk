# Equivalence of a layout netlist with the RTL: gatesyn writes the RTL as the
# reference, and eqcheck proves the netlist against it with the inner stages
# of synthesis as hints

EQ_EXE := eqcheck
EQ_THREADS := 4
EQ_BUDGET_S := 600
EQ_JOB := $(TOOLS_DIR)/eqcheck_job.yaml

# Design
design_value = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	v = $(1); print(" ".join(v) if isinstance(v, list) else v)')
EQ_TOP = $(call design_value,d["top"])
EQ_CLOCKS = $(call design_value,[clock["port"] for clock in d["clocks"]])
EQ_MACROS = $(call design_value,d["macros"])
# The RTL ties the scan outputs low, and layout drives them from the chains.
EQ_REMOVED_PORTS := scan_out

# Reference: the RTL as synthesis reads it, with the register files as black
# boxes and without the scan outputs
EQ_REF = $(SYNTH_EXE) ref --top $(EQ_TOP) --threads $(EQ_THREADS) --ignore-assertions \
	$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix --blackbox ,$(EQ_MACROS)) \
	$(addprefix --remove-port ,$(EQ_REMOVED_PORTS))

# Netlist: the removed outputs leave the port list and become plain wires
EQ_DROP_PORTS = PORTS='$(EQ_REMOVED_PORTS)' perl -ne \
	'BEGIN { %drop = map { $$_ => 1 } split " ", $$ENV{PORTS} } \
	if (!$$body) { \
		$$head .= $$_; next unless /\);/; \
		$$head =~ s{(module\s+\S+\s*\()(.*?)(\);)}{$$1 . join(",", grep { (my $$port = $$_) =~ s/\s+//g; \
			!$$drop{$$port} } split(/,/, $$2)) . $$3}se; \
		$$_ = $$head; $$body = 1; \
	} \
	s{^(\s*)output(\s*\[[^\]]*\])?\s+(\S+);}{$$drop{$$3} ? "$$1wire" . ($$2 // "") . " $$3;" : $$&}e; \
	print'

# Registers of the netlist renamed to the RTL's, from a map of netlist
# instance and RTL register (EQ_REGISTER_MAP), so that eqcheck pairs them by
# name: an ECO's spare flops, which keep their spare names in the layout.
# gatesyn names a register's flop after it with the suffix $_DFF_P_.
EQ_REGISTER_MAP ?=
EQ_RENAME_REGISTERS = MAP=$(EQ_REGISTER_MAP) perl -i -ne \
	'BEGIN { open(my $$map, "<", $$ENV{MAP}) or die "no register map $$ENV{MAP}\n"; \
		while (<$$map>) { next if /^\#/ || !/\S/; my ($$from, $$to) = split; $$rename{$$from} = $$to; } } \
	if (/^(\s*\S+\s+)(\S+)(\s*\(.*)$$/s && exists $$rename{$$2}) { \
		$$_ = "$$1\\$$rename{$$2}\$$_DFF_P_ $$3"; $$done{$$2} = 1; } \
	print; \
	END { my @missing = grep { !$$done{$$_} } sort keys %rename; \
		die "register map: no instance @missing in the netlist\n" if @missing; }'

# Proof of netlist $(1) in folder $(2)
# eqcheck refuses a path through a link and inputs in the folder it runs in,
# so it runs in the real folder with its inputs in in/. Exit 2 (no answer
# within the budget) fails like any other exit but 0.
define EQ_PROVE
set -e; start=$$SECONDS; dir=$$(realpath -m $(2)); \
[ -d $(SYNTH_DIR)/stages ] || { echo "$(EQ_EXE): no stages in $(SYNTH_DIR); synthesize again" >&2; exit 1; }; \
stages=$$(realpath $(SYNTH_DIR)/stages); \
rm -rf $$dir; mkdir -p $$dir/in; echo "$(1)" > $$dir/netlist.txt; \
source $(SYNTH_SETTINGS); \
$(EQ_REF) $$(printf -- '--lib %s ' $$SLOW_LIB_FILES) -o $$dir/in/ref.v --findings $$dir/in/ref.findings \
	$(RTL_FILES) > $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
$(EQ_DROP_PORTS) $$(realpath $(1)) > $$dir/in/net.v; \
$(if $(EQ_REGISTER_MAP),$(EQ_RENAME_REGISTERS) $$dir/in/net.v;) \
libraries=$$(printf "'%s', " $$(realpath $$SLOW_LIB_FILES)); \
clocks=$$(printf "'%s', " $(EQ_CLOCKS)); \
sed -e "s|@TOP@|$(EQ_TOP)|" -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	-e "s|@STAGES@|$$stages|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	$(EQ_JOB) > $$dir/job.yaml; \
cd $$dir; status=0; \
$(EQ_EXE) --config job.yaml 2>&1 | tee run.log || status=$$?; \
echo "$(EQ_EXE): exit $$status after $$((SECONDS - start)) s, in $$dir"; \
exit $$status
endef
