# s_axi_wdata[5] one slot east in the abstract
/PIN s_axi_wdata\[5\]$/ { inside = 1 }
/END s_axi_wdata\[5\]$/ { inside = 0 }
inside && $1 == "RECT" {
    printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 0.24, $3, $4 + 0.24, $5
    next
}
{ print }
