# Not equivalent: bit 2 inverted only in the count that a slot stores
s/^module cpc_sweeper (/module cpc_sweeper_store_flip (/
s/^      slots_since_sweep <= slots_since_sweep + 5'd1;$/      slots_since_sweep <= (slots_since_sweep + 5'd1) ^ 5'b00100;/
