// the search's gate in the RTL is the kit's ICGx1 cell
bind ICGx1_ASAP7_75t_R search_gate_check u_search_gate_check (.search_clk(GCLK));
