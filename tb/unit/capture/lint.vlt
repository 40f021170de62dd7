`verilator_config

// the shared package carries constants of every unit
lint_off -rule UNUSEDPARAM -file "*pucch_pkg.sv"

// level outputs of the FIFOs are not needed at every instance
lint_off -rule PINCONNECTEMPTY -file "*capture*"

// register data bits that no register holds
lint_off -rule UNUSEDSIGNAL -file "*capture_registers.sv" -match "*request_data*"
lint_off -rule UNUSEDSIGNAL -file "*capture_registers.sv" -match "*wdata*"

// bits 33:32 of a frame word carry nothing
lint_off -rule UNUSEDSIGNAL -file "*capture_lane.sv" -match "*chosen*"

// the crossing FIFOs close on their resets asynchronously, the other flops take
// the same released resets synchronously
lint_off -rule SYNCASYNCNET -file "*capture_controller.sv"
