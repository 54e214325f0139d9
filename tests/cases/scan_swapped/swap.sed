s/scan_out\[2\]/scan_out@swap@/g
s/scan_out\[5\]/scan_out[2]/g
s/scan_out@swap@/scan_out[5]/g
