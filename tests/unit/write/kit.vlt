`verilator_config
// The PDK models are read as shipped; their lint findings are not ours.
lint_off -file "*/libs.ref/sg13g2_*"
