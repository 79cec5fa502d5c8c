# Broken bank: slots also come while the bank is in reset
s/^  assign issue_slot = phase && !rst;$/  assign issue_slot = phase;/
