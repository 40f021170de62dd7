`verilator_config

// the package carries constants that only some units or testbenches use
lint_off -rule UNUSEDPARAM -file "*rtl/pucch_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/sequencer/sequencer_pkg.sv"

// the simulation models of the ECP5 primitives carry a timescale, the RTL does not
lint_off -rule TIMESCALEMOD

// the SDRAM is single data rate, so the falling-edge output of each IDDRX1F is open
lint_off -rule PINCONNECTEMPTY -file "*rtl/pucch_top.sv" -match "*'Q1'*"

// the capture controller leaves the level outputs of some FIFOs open
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture*"

// capture request bits that no register holds, and frame word bits 33:32, which carry nothing
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_registers.sv" -match "*request_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_registers.sv" -match "*wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/capture_lane.sv" -match "*chosen*"

// status outputs of units that the top level has no use for yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/pucch_top.sv" -match "*'buffer_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pucch_top.sv" -match "*'page_select'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pucch_top.sv" -match "*'page_bank'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/pucch_top.sv" -match "*partial_clearing*"

// some units reset asynchronously and others synchronously; every reset is
// released synchronously by its reset synchronizer, so both uses are safe
lint_off -rule SYNCASYNCNET
