# expect: MAX_ROUTING_LAYER
# Signals routed up to TopMetal1, which the grid and the chip use.
export MAX_ROUTING_LAYER = TopMetal1
