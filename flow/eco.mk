# ECO stage on the routed database, included by flow.mk

.PHONY: eco

# Like the stages above, the ECO keeps a sha256 of its inputs beside its results, and
# here the routed database is one of them. The stage is redone when the stamp
# differs or a result is missing.
ECO_RESULTS = $(addprefix $(FLOW_RESULTS)/7_eco.,odb def v spef gds)
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/eco_swap.tcl flow/eco_extract.tcl flow/eco.mk
# pinned, like the detailed route's, since the incremental route's result depends on it
ECO_THREADS = 14

# Where the incremental route stops on a pin without an access point, eco.tcl names
# the pin's cell in 7_eco_reroute_cells.txt and fails, and the stage runs again in a
# new session with that cell's wires routed again too, at most three times in all.
# The GDS is merged from the ECO's DEF as the flow's finish stage merges its own.
eco: final
	@hash=$$(cd $(FLOW_PROJECT) && { echo '$(FLOW_DONT_USE)'; sha256sum $(ECO_INPUTS) $(FLOW_RESULTS)/6_final.odb; } | sha256sum | cut -c1-64); \
	stamp=$(FLOW_RESULTS)/7_inputs.sha256; \
	if [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ] && ls $(ECO_RESULTS) > /dev/null 2>&1; then \
	  echo "eco: up to date"; \
	  exit 0; \
	fi; \
	rm -f $(FLOW_RESULTS)/7_*; \
	for attempt in 1 2 3; do \
	  stem=7_eco; [ $$attempt = 1 ] || stem=7_eco_attempt$$attempt; \
	  $(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=$$stem && break; \
	  cells=$$(cat $(FLOW_RESULTS)/7_eco_reroute_cells.txt 2>/dev/null | wc -l); \
	  if [ $$attempt = 3 ] || [ $$cells -lt $$attempt ]; then exit 1; fi; \
	  echo "eco: attempt $$attempt stopped on a pin without an access point, so the stage runs again"; \
	done; \
	[ -f $(FLOW_RESULTS)/7_eco.def ] || exit 1; \
	eval "$$($(ORFS) print-GDS_FILES print-GDS_ALLOW_EMPTY print-KLAYOUT_CMD print-OBJECTS_DIR print-LOG_DIR print-UTILS_DIR print-SCRIPTS_DIR \
	  | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p')"; \
	$$SCRIPTS_DIR/klayout.sh -zz -rd design_name=bauska \
	  -rd in_def=$(FLOW_RESULTS)/7_eco.def \
	  -rd in_files="$$GDS_FILES" \
	  -rd seal_file="" \
	  -rd out_file=$(FLOW_RESULTS)/7_eco.gds \
	  -rd tech_file=$$OBJECTS_DIR/klayout.lyt \
	  -rd layer_map="" \
	  -r $$UTILS_DIR/def2stream.py > $$LOG_DIR/7_eco_merge.log 2>&1 || { tail -20 $$LOG_DIR/7_eco_merge.log; exit 1; }; \
	echo $$hash > $$stamp
