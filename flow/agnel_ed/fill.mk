# fill up to the die's edge. the partitions' abstracts keep the top's fill off them
export FILL_AREA = Die
