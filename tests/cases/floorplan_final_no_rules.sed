# Drop the non-default rules that the clock nets name
/^NONDEFAULTRULES /,/^END NONDEFAULTRULES$/d
