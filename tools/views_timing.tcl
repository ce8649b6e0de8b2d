# Timing settings of the Liberty views

# Time each input of a gate alone, as sign-off's timer does
# By default the router's timer takes two inputs of a gate that share one net as
# switching together, which made the early delay of a tied AO32x1 14 ps shorter
# than the kit tables give, and the views asked that much more hold at the ring
# address inputs than sign-off finds in the block.
set_joint_inputs 0
