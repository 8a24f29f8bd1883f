s/^module wfe_reset_sync (/module wfe_reset_sync_first (/
/^      stage_first <= 1'b0;/d
