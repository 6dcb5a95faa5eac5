# Supply connection of new cells

# The placer, the port buffering and the repairs add cells after the power
# grid step, and the flow itself connects them only at the final report, so
# connect them to the supplies here.
global_connect
