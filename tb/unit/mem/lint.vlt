`verilator_config
// Waivers for the shared package, reset and I/O wrapper files, linted here with this unit
lint_off -rule DECLFILENAME -file "*rtl/common/tgen_io.sv"
lint_off -rule DECLFILENAME -file "*rtl/common/tgen_reset_sync.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/tgen_pkg.sv"
// The domain reset is asynchronous in the reset copies and synchronous everywhere else
lint_off -rule SYNCASYNCNET -file "*rtl/mem/tgen_mem_system.sv"
