# Spares that the kit-update ECO puts to use, one instance name a line, which the spare report leaves out
# of its bars. The ECO uses none.
