# Partition sign-off, revision a0

# The configuration includes one file a revision. Revision a0 is laid out
# from synthesis and adds nothing here.
