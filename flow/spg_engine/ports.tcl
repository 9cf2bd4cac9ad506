# Once the reset ports' paths through the synchronizers' clears are timed, repair hangs the synchronizer's
# clear straight on the port net in place of its buffer, and sign-off wants a buffer at every port. The two
# port nets are kept as buffer_ports leaves them.
set_dont_touch [get_nets {rst_n reg_rst_n}]
