bind fb_tb fb_level_trace u_level_trace (.*);
