# Register array mapping

# Map every register array to flops one word at a time, ahead of synth. Its
# memory pass would join the words of an array into wider ones and fold address
# registers into read ports, so those flops would lose their RTL names
# (waiter_tag_q[5][3]).
yosys proc
yosys memory_collect
yosys memory_map
