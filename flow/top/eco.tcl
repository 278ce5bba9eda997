# The top has no edits of its own ahead of the timing repair rounds.
