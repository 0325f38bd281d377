# Router sessions of the hand-off views: the layout views, the timing models and the read-back of
# the abstract and models in a wrapper.
VIEWS_PNR = $(PNR_EXE) -exit -no_splash -threads $(VIEWS_THREADS)

# Busy layers are closed over the block and keep their shapes only within 5 um of its edge, so
# the top reaches the pins from outside and routes over the block on M8 and M9 between the straps.
VIEWS_LEF_OPTIONS := -edge_detail 5
