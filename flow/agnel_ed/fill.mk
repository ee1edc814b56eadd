# fill up to the die's edge. the partitions' abstracts keep the top's fill off them on Metal1 to TopMetal1. on
# TopMetal2 they carry no obstruction, since the grid generator drops the top's straps over an abstract that has
# one there (PDN-0233), so the partitions' outlines are kept out of the fill here
export FILL_AREA = Die
export FILL_MACRO_KEEPOUT = agnel_channel TopMetal2
