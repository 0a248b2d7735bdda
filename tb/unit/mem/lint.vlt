`verilator_config
// Waivers for the shared package and I/O wrapper files, linted here with this unit
lint_off -rule DECLFILENAME -file "*rtl/common/tgen_io.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/common/tgen_pkg.sv"
