# Pin placement of the compact outline

# Keep the ring node number in release 1.1's order, most significant bit westmost, which the
# placer alone does not on this outline.
set ORDERED_PIN_BUSES {ring_node_id descending}
