# Hold is repaired at the tree stage only. The global route's repair padded
# another 317 to 330 paths, and the tile meets hold at sign-off without them.
set ::env(HOLD_SLACK_MARGIN) -1000
