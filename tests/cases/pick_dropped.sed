# Deliberately wrong bank for the pair test: the distance compares leave out the pick bit, so slots i and
# i + 128 look alike to the forward select.
/assign near_update = /s/head_index == lookup_index/head_index[6:0] == lookup_index[6:0]/
/assign near_write = /s/head_index == update_index/head_index[6:0] == update_index[6:0]/
