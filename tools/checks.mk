# Tools of the own checks

# Database and netlist scripts
CHECK_PNR_RUN = $(PNR) -threads $(CHECK_THREADS) -no_splash -exit

# Lines of a check's log without the tool's own notes and file stamps
CHECK_LOG_LINES = grep -v -E '^\[(INFO|WARNING) [A-Z]+-[0-9]+\]|^(read|wrote) .*generated-by|^generated-by'

# Four-state netlist simulation with the cells' timing off: $(1) file list, $(2) top, $(3) build cache
# Stop a hung run after 600 s of wall-clock time.
CHECK_SIM_RUN = timeout 600 $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads 1 \
  --build-threads $(CHECK_THREADS) --cache $(3)
