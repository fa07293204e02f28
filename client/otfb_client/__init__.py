"""Host client of the one-turn feedback board"""
