`verilator_config

// PDK models are not ours to change
lint_off -file "*/libs.ref/*"

// Scan chains are stitched into the netlists after placement
lint_off -rule UNUSEDSIGNAL -file "*/drz_band.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/drz_top.sv" -match "*scan_in*"

// Rounding keeps the top six bits of the frame-weight product
lint_off -rule UNUSEDSIGNAL -file "*/drz_overlap.sv" -match "*weighted*"

// The remainder of the last division step is not needed
lint_off -rule UNUSEDSIGNAL -file "*/drz_normalizer.sv" -match "*sixth_steps*"

// The memory wrapper leaves the unused port A read data open
lint_off -rule PINCONNECTEMPTY -file "*/drz_sram_1024x32.sv"

// Sizes that other units read, seen unused when the partition or the
// controller is linted alone
lint_off -rule UNUSEDPARAM -file "*/drz_pkg.sv"

// The op check is disabled by the synchronized reset, which the flops take
// asynchronously
lint_off -rule SYNCASYNCNET -file "*/drz_band.sv" -match "*rst_sync_n*"

// Registers are 16 bits wide at most
lint_off -rule UNUSEDSIGNAL -file "*/drz_regs.sv" -match "*ring_write_data*"

// The request synchronizer is built without a reset
lint_off -rule UNUSEDSIGNAL -file "*/drz_sync.sv" -match "*rst_n*"
