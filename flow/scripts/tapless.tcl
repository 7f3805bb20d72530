# The kit's cells carry their own well ties, so rows get no tap or end cells; rows are only cut around macros.
cut_rows
