# Layout tool options of the back-end stages

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves part
# of the specification's 80 ps for routing and extraction.
PNR_CTS_OPTIONS := -max_skew 50

# laypnr's hold repair also pads ends that meet the hold margin narrowly (RSZ-9495), 1,308 buffers on
# global routes. -hold_missed_only repairs only the ends under the margin.
PNR_HOLD_OPTIONS := -hold_missed_only
export HOLD_TOOL_OPTIONS := $(PNR_HOLD_OPTIONS)
