# Bowfin-WCU function-mode exceptions, read after bowfin_wcu.sdc in the function mode only

# Scan inputs: setup is false in the function mode, hold stays
# The function mode holds scan_en and test_mode at 0 (case analysis in bowfin_wcu.sdc), so every scan flop takes
# its functional input and no register or output but scan_out depends on scan_in. Proof: in the RTL the scan
# inputs reach nothing but the slices' scan_in ports, which no logic in the slice reads (the chains are stitched
# by the flow), and sign-off's equivalence check proves the final netlist equal to the RTL at scan_en = 0 and
# test_mode = 0 for every register and every output but scan_out. The shift mode times these paths in full.
set_false_path -setup -from [get_ports {scan_in[*]}]
