# Pin placement of release 1.2

# Every signal pin stays where release 1.1 has it, so that the release drops into 1.1's place. The
# places are the grade's file, written from 1.1's final DEF.
set PIN_PLACES_FILE flow/settings/1ghz/pin_places.tsv
