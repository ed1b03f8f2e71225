# Simulator command of the project's own checks

# Included by checks.mk. The command takes -f FILE, --top NAME and plusargs, runs at once in four states and
# exits non-zero on $error. Netlists run with the cell models' specify blocks off, from unknown registers.
CHECK_SIM = poppy sim --timescale 1ns/1ps --threads $(TOOL_THREADS)
CHECK_NETLIST_SIM = $(CHECK_SIM) -nospecify
