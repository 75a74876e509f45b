# a spare's output on the net of the reset port, which has loads
/^NETS /,/^END NETS/s/( PIN core_rst_n )/& ( spare_c01_nand2x1_0 Y )/
