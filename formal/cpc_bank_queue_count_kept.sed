# Broken queue: the count of the last edge's writes is left out of the reset
/^      added_count <= '0;$/d
