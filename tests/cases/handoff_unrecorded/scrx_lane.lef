# ============================================================================
# scrx_lane.lef : hand-off file without its run record
# ============================================================================
VERSION 5.8 ;
END LIBRARY
