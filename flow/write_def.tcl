# Layout database to DEF, for the picture and sign-off tools
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
