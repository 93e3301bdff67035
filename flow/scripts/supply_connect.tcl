# Buffers and cells added since the grid was built join VDD and VSS by the
# grid's own connection rules; ORFS itself connects them only at the end.
global_connect
