# simulator runs of the reset entry bench of releases 3.2 and 4.1
RESET_ENTRY_SIMULATOR := poppy sim
RESET_ENTRY_SIM_OPTIONS := --seed 1 -nospecify --threads 1 --build-threads 1

# $(1) file list, $(2) top of the design, $(3) test, $(4) log
reset_entry_run = $(RESET_ENTRY_SIMULATOR) -f $(1) --top reset_entry_tb +define+RESET_ENTRY_TOP=$(2) \
  $(RESET_ENTRY_SIM_OPTIONS) +test=$(3) > $(4) 2>&1
