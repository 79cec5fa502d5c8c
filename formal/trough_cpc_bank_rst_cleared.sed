# Broken top: the synchronized reset clears the bank resets instead of setting them
s/^      bank_rst <= '1;$/      bank_rst <= '0;/
