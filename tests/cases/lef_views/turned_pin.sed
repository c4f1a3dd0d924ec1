# expect: direction is INPUT, was OUTPUT
# The interrupt output becomes an input.
/^  PIN apb_irq$/,/^  END apb_irq$/ s/DIRECTION OUTPUT/DIRECTION INPUT/
