# base revision: no goal of its own beyond signoff/bauska-bounds.goals.toml, which both
# revisions include. The file stays, since the configuration includes the goals file
# of each revision by name.
