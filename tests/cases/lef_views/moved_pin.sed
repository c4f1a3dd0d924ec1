# expect: shapes differ
# The first pin shape moves far to the east.
0,/^ *RECT / s/RECT  *\([0-9.]*\) /RECT  9\1 /
