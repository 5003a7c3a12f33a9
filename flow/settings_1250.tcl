# PINS
# The grade keeps release 1.0's abstract, so every pin stands where the released one does.
set pin_abstract views/carmanah_mas.lef
