s/^module wfe_chan_response (/module wfe_chan_response_slot_clear (/
s/^\(        end else if (even_advance && head_even_slot == 7'(slot)\)) begin/\1 \&\& slot != 26) begin/
