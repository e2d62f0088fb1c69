# Bad input of scripts/assert_bench.sh (design review M2's control): the
# interpolation reads the table word and its tags before the read-data
# register, so the weight path is one stage short and every tap reaches the
# accumulators a cycle early.
/^  \/\/ INTERPOLATION$/,$ {
  s/\bdata_word\b/table_word/g
  s/\bdata_\(valid\|first\|x\|y\|pixel\|fraction\)\b/word_\1/g
}
