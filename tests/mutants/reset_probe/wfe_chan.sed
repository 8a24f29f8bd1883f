s/^module wfe_chan #(/module wfe_chan_reset_first #(/
s/^  wfe_reset_sync u_core_reset (/  wfe_reset_sync_first u_core_reset (/
