# Pair survivor 2 on rtl/pastelle_mac_array.sv: fetch_valid stuck at 1
s/fetch_valid <= 1'b0;/fetch_valid <= 1'b1;/
s/fetch_valid <= issue_valid;/fetch_valid <= 1'b1;/
