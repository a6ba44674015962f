# Ring stop changes

# Metal-only changes apply to the routed database, which no stage makes yet.
error "no change is planned for $design"
