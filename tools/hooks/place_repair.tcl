# The router's repair also buffers nets against coupling from their neighbours, slice inputs at
# the top among them, which no limit of the project asks for. Those cures stay off from placement
# on; the setting is kept in the database.
set_signoff_parts -noise_cures 0
