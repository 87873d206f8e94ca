`verilator_config
// The PDK models are read as shipped, so their own findings are not ours.
lint_off -file "*/libs.ref/sg13g2_*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/sg13g2_*"
