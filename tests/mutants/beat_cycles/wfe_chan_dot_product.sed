s/^    if (BEAT_CYCLES > 1) begin : g_multi_cycle$/    if (!(BEAT_CYCLES > 1)) begin : g_multi_cycle/
