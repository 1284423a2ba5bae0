/u_occ_\(dev\|bs\)\.u_burst_gate\.u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/
