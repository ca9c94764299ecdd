# Deck settings of the sign-off; -D decks=signoff/ambleside_fec.density.toml adds the kit's density rules
