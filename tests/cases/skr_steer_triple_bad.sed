# 3 root + 1 after root digit 3 one too high
/default: root_triple_next = /s/+ 15'd1, 2'b10/+ 15'd1, 2'b11/
