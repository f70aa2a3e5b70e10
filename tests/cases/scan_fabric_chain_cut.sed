# deliberate test bug: the second stage of the core reset flag's synchronizer on hclk loses its scan input, so that chain 16 breaks there
/^ *SDFH[^ ]* \\reg_bridge\.core_reset_sync\.data_out/,/;/s/\.SI([^)]*)/.SI(1'b0)/
