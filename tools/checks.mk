# How the project's own sign-off checks run their Tcl scripts and simulations. Timing
# sessions run in laypnr, one thread each, three at a time. Poppy runs with the kit's
# delays off, since the checks' own scan cell models carry the delay that orders each edge.
# Each function takes the layout arguments of the checks: $(call check_flat_timing,ARGUMENTS).
CHECK_THREADS := 3
CHECK_SESSION := $(LAYOUT) -no_splash -threads 1 -exit
CHECK_SIMULATE := poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify -f {files} --top {top}

check_scan_shift = python3 checks/scan_shift.py --session "$(CHECK_SESSION)" --simulate "$(CHECK_SIMULATE)" $(1)
check_flat_timing = python3 checks/flat_timing.py --session "$(CHECK_SESSION)" --jobs $(CHECK_THREADS) $(1)
check_clock_skew = python3 checks/clock_skew.py --session "$(CHECK_SESSION)" --jobs $(CHECK_THREADS) --shift-window-ps $(SHIFT_WINDOW_PS) $(1)
check_idle_power = python3 checks/idle_power.py --session "$(CHECK_SESSION)" --jobs 2 --simulate "poppy sim --threads 2 --seed 1 -nospecify -f {files} --top {top}" --activity "--activity {file} --activity-scope {scope} --activity-from {start_ps}" $(1)
check_standby_netlist = python3 checks/standby_netlist.py --simulate "poppy sim --threads $(CHECK_THREADS) --seed 1 -nospecify -f {files} --top {top}" $(1)
