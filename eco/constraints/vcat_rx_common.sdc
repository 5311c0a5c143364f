../../flow/constraints/vcat_rx_common.sdc