# Top synthesis fixes

# Drop the lane's loop variable from the black boxes
# slang hands the lane's generate variable to each black-box instance as a
# parameter, and the timing tools' netlist reader rejects parameters.
setparam -unset slot t:vlsu_lane
