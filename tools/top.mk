# ============================================================================
# top.mk : top flow settings that only laypnr takes
# ============================================================================

# The limits of its tree builder, the trunk's layers, and repair on
# extracted wires after detailed routing
PNR_TOP_SETTINGS  = TOP_CTS_LIMITS='-max_skew 40 -max_slew 35' \
                    TOP_TRUNK_LAYERS_TCL=$(CURDIR)/tools/top_trunk_layers.tcl \
                    POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/top_post_route.tcl
