# reset entry of the ports on releases 3.2 and 4.1, and on release 3.0 for the failing run
include tools/lp3.mk

RESET_ENTRY_BENCH := lp3/tb/reset_entry_tb.sv
RESET_ENTRY_TESTS := command core axi
LP3_CHECKS := $(LP3_BUILD)/checks
LONG2_CHECKS := $(LONG2_BUILD)/checks

# $(1) copy, $(2) its RTL, $(3) folder
reset_entry_files = rm -rf $(3) && mkdir -p $(3) && \
  $(call check_sim_files,$(3)/sources.f,$(sort $(wildcard $(1)/rtl/models/*.sv)) $(2) $(RESET_ENTRY_BENCH),$(CELL_MODELS))

# Every test must print its pass line: $(1) copy, $(2) its RTL, $(3) folder, $(4) top of the design
define reset_entry_pass
$(call reset_entry_files,$(1),$(2),$(3)); \
status=0; for test in $(RESET_ENTRY_TESTS); do \
  $(call reset_entry_run,$(3)/sources.f,$(4),$$test,$(3)/$$test.log); result=$$?; \
  line=$$(grep -E "^RESET ENTRY (PASS|FAIL) $$test:" $(3)/$$test.log | tail -n 1); \
  if [ $$result = 0 ] && echo "$$line" | grep -q '^RESET ENTRY PASS'; then echo "$$test: $$line"; \
  else grep -m 5 -E 'FAIL|rror' $(3)/$$test.log; echo "$$test: FAIL"; status=1; fi; \
done; exit $$status
endef

lp3-reset-entry: lp3-source
	@$(call reset_entry_pass,$(LP3_SOURCE),$(LP3_RTL_SOURCES),$(LP3_CHECKS)/reset_entry,$(TOP))

long2-reset-entry: long2-source
	@$(call reset_entry_pass,$(LONG2_SOURCE),$(LONG2_RTL_SOURCES),$(LONG2_CHECKS)/reset_entry,$(LONG_TOP))

# Release 3.0 takes a command, a transfer or shows a response in each case, so every test must
# fail there on its own checks and not for want of a run.
LP3_UNMENDED := $(LP3_CHECKS)/reset_entry_unmended

lp3-reset-entry-fail: lp-source
	@$(call reset_entry_files,$(LP_SOURCE),$(LP_RTL_SOURCES),$(LP3_UNMENDED)); \
	status=0; for test in $(RESET_ENTRY_TESTS); do \
	  if $(call reset_entry_run,$(LP3_UNMENDED)/sources.f,$(TOP),$$test,$(LP3_UNMENDED)/$$test.log); then \
	    echo "$$test: passed on release 3.0"; status=1; \
	  elif grep -q "^RESET ENTRY FAIL $$test:" $(LP3_UNMENDED)/$$test.log; then \
	    grep "^RESET ENTRY FAIL $$test:" $(LP3_UNMENDED)/$$test.log; echo "$$test: failed on release 3.0, as it should"; \
	  else grep -m 5 'rror' $(LP3_UNMENDED)/$$test.log; echo "$$test: did not run to its checks"; status=1; fi; \
	done; exit $$status

.PHONY: lp3-reset-entry long2-reset-entry lp3-reset-entry-fail
