# Crosstalk cures of the router's repair

# Turn off the repair's cures of nets that neighbours could disturb. No limit
# of the specification asks for them, and at the top they buffered 37,523
# nets into or over the slices, which filled the band (runs R38, R44).
set_signoff_parts -noise_cures 0
puts "noise cures: off"
