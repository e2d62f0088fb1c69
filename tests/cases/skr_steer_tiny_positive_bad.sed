# Fault that takes the tiny root of a positive b as if b were 0, used to show
# that frame 10 of frame_edges catches the positive branch of tiny_b.
/tiny_b = /s/: b_term\[2:0\];/: 3'd0;/
