# Metal-only ECO, step 3: the spliced DEF as the final database
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_spliced.def
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
