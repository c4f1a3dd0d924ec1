# expect: outline SIZE
# The block grows in width.
s/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/
