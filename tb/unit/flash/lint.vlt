`verilator_config

// the models are event-driven processes with blocking assignments and
// initialized state, not synthesizable logic
lint_off -rule BLKSEQ -file "*tb/models/*"
lint_off -rule PROCASSINIT -file "*tb/models/*"

// busy and power timings are parameters, never zero
lint_off -rule ZERODLY -file "*tb/models/*"

// counters and state that only the testbench reads
lint_off -rule UNUSEDSIGNAL -file "*tb/models/*"

// power loss is sampled by every SPI process of the flash
lint_off -rule SYNCASYNCNET -file "*tb/models/spi_flash.sv"
