# Input of scripts/assert_bench.sh: the top built with five lanes, the other
# value of LANES that the requirements allow.
s/^\(  parameter int LANES = \)4$/\15/
