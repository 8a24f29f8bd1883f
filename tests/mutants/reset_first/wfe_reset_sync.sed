/^      stage_first <= 1'b0;/d
