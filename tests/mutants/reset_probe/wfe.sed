s/^  wfe_chan u_chan6 (/  wfe_chan_reset_first u_chan6 (/
