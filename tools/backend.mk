# Layout tool options of the back-end stages

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The bound leaves part
# of the specification's 80 ps for routing and extraction.
PNR_CTS_OPTIONS := -max_skew 50
