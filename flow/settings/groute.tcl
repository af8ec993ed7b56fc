# Global routing settings

# Share of each layer's tracks held back from global routing, met1 to met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set congestion_iterations 50
