s/^  wfe_chan u_chan1 (/  wfe_chan_slot_clear u_chan1 (/
