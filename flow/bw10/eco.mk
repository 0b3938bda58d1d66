# ECO MARGINS
# The derivative repairs with the shared margins of flow/eco.mk.
