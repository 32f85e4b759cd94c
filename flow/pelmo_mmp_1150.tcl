# floorplan
# The outline and pins are those of Release 1.3, taken as given and not solved again from the
# netlist, whose larger area at 870 ps would round to another die.
set outline_given 1
set utilization_bound 0.53

# repair
# The quote beat registers' D pins take both a data bit, whose hold path needs buffers, and
# the quote_tvalid enable, whose setup path would then run through them. Hold repair acts on
# the data branch only.
set hold_held_enables {quote_tvalid}
set hold_held_registers {u_quote_ingress.beat_data*}

# The slew repair on extracted wires buffers the return multiplexer's select with small
# buffers that cost the select path about 40 ps, so setup is repaired again before hold.
set extracted_setup_margin 5

# scan
# The gated write-image branch came out 46 ps after the mean at the slow corner, over the
# port-register bound of 43.5 ps, where chains ended on its flops.
set scan_ends_ungated 1
