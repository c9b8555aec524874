# Pin placement of the 1.0 GHz grade

# Every signal pin stays where release 1.1 has it, so that the grade drops into the same place. The
# scan pins would otherwise follow the ends of the chains, which move with the placement.
set PIN_PLACES_FILE flow/settings/1ghz/pin_places.tsv
