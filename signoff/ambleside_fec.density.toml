# Deck settings with the kit's density rules
[decks]
density = true
