# Top marker mending after an incremental route

# Mend what markers the incremental route of the ECO's own steps leaves, so
# that the extraction accepts the layout.
set markers [finish_route]
puts "eco: $markers router markers after the incremental route"
