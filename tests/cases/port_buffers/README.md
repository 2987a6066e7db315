Inputs of `scripts/port_buffers.py`: a two-module design whose partition
has one port pin that drives logic directly (`data[1]`) and one output driven
by a flip-flop (`ready`), so the check must fail on `bad_partition.v`, and
passes on `good_partition.v`.
