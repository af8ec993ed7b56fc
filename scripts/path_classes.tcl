# Classes of timing path

# Endpoint patterns, first match wins
set path_classes {
    "estimator lag products"        {^u_estimator\.g_lag_product}
    "estimator cross-spectrum"      {^u_estimator\.u_cross\.}
    "estimator accumulators"        {^u_estimator\.(sum_|g_lag_sum)}
    "estimator snapshots"           {^u_estimator\.g_snapshot}
    "estimator weights and indexes" {^u_estimator\..*(weight|index_)}
    "estimator magnitudes"          {^u_estimator\..*(mag|split_|large|small)}
    "estimator, other"              {^u_estimator\.}
    "corrector scale multiply"      {^u_output\.u_corrector\..*(scale|round|result|product_[xy])}
    "corrector rotation steps"      {^u_output\.u_corrector\..*step}
    "corrector gain multiplier"     {^u_output\.u_corrector\..*(gain|multiplier)}
    "corrector ramp and angle"      {^u_output\.u_corrector\.}
    "output sequencer"              {^u_output\.}
    "solver CORDIC"                 {^u_solver\.u_cordic\.}
    "solver divider"                {^u_solver\.u_divider\.}
    "solver, other"                 {^u_solver\.}
    "store"                         {^u_store\.}
    "writer"                        {^u_writer\.}
    "register file and port"        {^u_reg}
    "output ports"                  {^(out_|in_ready|reg_|scan_out)}
    "other"                         {.}
}

proc path_class {end} {
    foreach {name pattern} $::path_classes {
        if {[regexp $pattern $end]} { return $name }
    }
    error "classes: no class for $end"
}
