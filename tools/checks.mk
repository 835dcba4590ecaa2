# simulator runs of the project's own checks
CHECK_SIMULATOR := poppy sim
CHECK_SIM_OPTIONS := --seed 1 -nospecify --threads 2 --build-threads 2

# file list: $(1) list, $(2) sources, $(3) cell and macro libraries, $(4) include folders
check_sim_files = printf '%s\n' $(2) > $(1) && printf -- '-v %s\n' $(3) >> $(1) $(if $(4),&& printf -- '+incdir+%s\n' $(4) >> $(1))

# four-state run, which exits non-zero on $error: $(1) file list, $(2) bench top, $(3) log
check_sim_run = $(CHECK_SIMULATOR) -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) > $(3) 2>&1
