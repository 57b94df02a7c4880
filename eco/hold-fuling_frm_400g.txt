# Scan hop from instance 3's gearbox into instance 1's, +8.2 ps at FF on the
# base layout of run 29 in sign-off
u_interleaver.g_instance[1].u_gearbox.take[217]$_DFF_P_
