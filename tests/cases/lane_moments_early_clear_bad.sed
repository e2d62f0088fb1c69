# Bad input of scripts/assert_bench.sh (design review M1's control): m10 is
# cleared by the first-tap flag of the stage before its own, so converter 2
# reads an accumulator that the next pass has already cleared.
s/m10 <= 24'(base(40'(m10), first1\[0\])/m10 <= 24'(base(40'(m10), first)/
