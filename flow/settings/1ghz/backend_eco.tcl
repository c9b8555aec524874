# Engineering change settings of the 1.0 GHz grade

# Sign-off read hold at FF 2.9 ps below the flow's own extraction on the grade's layout (+3.2 against
# +6.1 ps), and a top level that times the block flat reads hold a few ps worse again. The ECO therefore
# repairs hold up to 10 ps on the flow's extraction.
set ECO_HOLD_TRIGGER 9
set ECO_HOLD_MARGIN 10
