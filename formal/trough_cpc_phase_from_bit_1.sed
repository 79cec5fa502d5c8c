# Broken top: the bank phase taken from bit 1 of the cycle count
s/^  assign phase = cycle\[0\];$/  assign phase = cycle[1];/
