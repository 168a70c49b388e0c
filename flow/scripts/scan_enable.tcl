# Function holds scan_en low by case analysis. The stages after the tree
# free it again, so that the scan paths into the SI pins are timed and get
# their hold repaired together with the function paths. Held at 1, as in
# shift, it would stop OpenSTA passing any edge through the clock gates,
# whose SE it drives, and leave the gated registers untimed. scan_en itself
# changes only while both clocks are stopped, so its own paths, which reach
# the apb_clk gates too, are false paths here as in every mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
