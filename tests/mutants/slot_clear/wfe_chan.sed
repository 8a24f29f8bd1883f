s/^module wfe_chan #(/module wfe_chan_slot_clear #(/
s/^  wfe_chan_response u_response (/  wfe_chan_response_slot_clear u_response (/
