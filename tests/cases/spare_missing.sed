# one spare removed, with its pins on the tie net
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_c01_nand2x1_0 /d
}
/^NETS /,/^END NETS/s/ *( spare_c01_nand2x1_0 [A-Za-z0-9]* )//g

# the component count one less, so that the DEF stays consistent
/^COMPONENTS [0-9]* ;$/{
  s/ ;$//
  :borrow
  s/0\(_*\)$/_\1/
  t borrow
  s/1\(_*\)$/0\1/
  t nines
  s/2\(_*\)$/1\1/
  t nines
  s/3\(_*\)$/2\1/
  t nines
  s/4\(_*\)$/3\1/
  t nines
  s/5\(_*\)$/4\1/
  t nines
  s/6\(_*\)$/5\1/
  t nines
  s/7\(_*\)$/6\1/
  t nines
  s/8\(_*\)$/7\1/
  t nines
  s/9\(_*\)$/8\1/
  :nines
  s/_/9/g
  s/$/ ;/
}
