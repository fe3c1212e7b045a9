# Metal2 keeps half of its tracks for pin access. A larger share starved the gaps of the
# lower SRAM row, which hold no pins. Metal5 carries the straps over the SRAMs.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

