# NO EDITS
# The first routed top leaves its misses visible; its ECO round has no edits yet.
