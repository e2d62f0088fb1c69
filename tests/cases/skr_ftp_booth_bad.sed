# Booth digit 3 of both products with its sign bit inverted
/assign negative = \|&& !\?code\[2\]}}/s/code\[2\]/(code[2] ^ (j == 3))/g
